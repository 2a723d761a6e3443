Mutants: the surviving OCC mux mutant
=====================================

``signoff run signoff/flit_dll.toml --only mutants -v -j 4 --out
build/signoff/mutants_probe`` was run at commit 623319a on the frozen RTL and the bench as
committed. It caught 29 of the 30 mutants over all modules and 20 of 20 in control logic,
as the last runs had, and named the survivor:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 627 s
           pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (3 others proved equivalent)
           note: survivor 22 (all): rtl/clock_mux.sv:11: u_occ_core.u_scan_en_sync.data_in
           stuck at 0 at pin A of u_occ_pclk.u_test_mux.u_select_inv

Cause
-----

Mutant 22 ties the input of the select inverter in the test mux of the pclk OCC
(``u_occ_pclk.u_test_mux.u_select_inv``, line 11 of ``rtl/clock_mux.sv``) to 0. The net
is named after the core OCC's synchronizer because both OCCs take the ``scan_en`` port.
The inverted select is then always 1, so the AO22 cell gives ``gated_fast_clk | (scan_clk
& scan_en)`` instead of ``scan_en ? scan_clk : gated_fast_clk``. The two differ only while
``scan_en`` is high and the capture gate is open.

The mutant is not equivalent, because the capture gate does open while ``scan_en`` is high
in the bench's own entry into test mode:

1. The config run stops both fast clocks, raises ``scan_en`` and then ``test_mode``, and
   restarts the clocks. This keeps to the test protocol of the specification (Clocks and
   test).
2. In functional mode ``occ`` holds ``scan_en_last`` at 1 and ``pulse_state`` at 0. The
   synchronizer has not seen ``scan_en`` rise, because the clocks were stopped.
3. At the first pclk edge in test mode the synchronized ``scan_en`` is still 0 and
   ``scan_en_last`` is 1, which reads as a falling edge, so ``pulse_state`` steps to 1 and
   then 2. The synchronized ``scan_en`` reaches 1 at the third edge and returns it to 0.
4. ``capture_enable`` is high for two cycles, so the clock gate passes two pclk pulses
   while ``scan_en`` is still high.
5. In the design the test mux selects ``scan_clk``, which is held low, and the pair stops
   there. In the mutant the pair reaches every register of the line domain, and the flit
   on PIPE TX moves from beat 0 to beat 2 before the capture.

Note that the design itself opens the capture gate for these two cycles on every entry
into test mode made with the fast clocks stopped, and only the test mux keeps the pair
from the registers.

The bench missed this because it watched PIPE TX only from the fall of ``scan_en``. It
then saw two pulses move the flit from beat 2 to beat 4 and checked only that
``pipe_tx_valid`` was high and ``pipe_tx_flit_start`` low, which beat 4 also meets. No
other run enters test mode.

Test added
----------

In shift mode every register is clocked by ``scan_clk`` through both OCCs (specification,
Clocks and test), and every port is registered next to its pin (Interface, Ports). While
``scan_en`` is high and ``scan_clk`` is held low, no output can change. The config run's
capture sequence in ``tb/flit_dll_tb.sv`` now counts the changes of every functional
output (PIPE TX, the trace and the host stream outputs) from the rise of ``scan_en`` to
its fall, and again from its rise after the capture until ``test_mode`` falls. A change
in either window fails the run. ``scan_out`` is left out because it follows the chains.
The stimulus and the run's length are unchanged.

On a copy of the RTL with only this mutant (made for the purpose and not committed), the
config run in the simulator failed as expected:

.. code-block:: text

   [5261800000 ps] config: shift: 2 output changes with scan_en high and scan_clk low, the first at 5255500 ps
   BENCH FAIL

Run after
---------

``signoff run signoff/flit_dll.toml --only mutants -v -j 4 --out
build/signoff/mutants_after`` was run at commit fd4d6ee, with the bench change above
uncommitted in the tree (it was committed afterwards as a321e8c). The commits between
623319a and fd4d6ee change no file in ``rtl/``, ``tb/``, ``signoff/`` or ``design.json``,
the other uncommitted files in the tree were outside the RTL and this bench, and the draw
was the same.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 614 s
           pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (3 others proved equivalent)

   22,all,caught,test=config,rtl/clock_mux.sv:11: u_occ_core.u_scan_en_sync.data_in stuck at 0 ...
   [5261000000 ps] config: shift: 2 output changes with scan_en high and scan_clk low, the first at 5255000 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - mutants_probe
     - mutants_after
   * - mutants caught, all
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
   * - mutants caught, control
     - 20 of 20
     - 20 of 20
   * - survivors
     - 22 (``u_occ_pclk.u_test_mux``)
     - none
   * - check time
     - 627 s
     - 614 s

Every other mutant kept its verdict. Mutant 100 was caught by the replay run instead of
``random`` with seed 1.

With the change, ``make bench BENCH_BUILD=build/bench_mutant`` passed the model, the X
check and all eleven runs in the simulator. ``make bench-verilator`` with the same build
folder passed all eleven runs as well, and the runs stayed well inside the limit:

.. code-block:: text

   bench: 5.683972911 s for 11 runs, limit 40 s
   FIGURE tx_pclk_per_flit 8.000
   FIGURE rx_pclk_per_flit 8.000

Gate simulation was not run, so the new windows have not been checked on the synthesized
and final netlists. No clock edge should reach the registers there either while
``scan_en`` is high, but that is expected, not shown.

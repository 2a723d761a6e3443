Unit testbenches
================

The ten unit testbenches under ``tests/unit`` had no make target, so the assertions that
stand behind the link reset handshake, the FIFO's Gray pointers and the register bridge
had no recorded result. ``make unit-tests`` now runs each of them on the whole RTL with the
SRAM models, and a run passes on a clean exit with its pass line and no FAIL line.

.. list-table:: make -j 5 unit-tests, commit 3d09bb8 with the new target
   :header-rows: 1
   :widths: 30 70

   * - Testbench
     - Result line
   * - cfg_decoder
     - 1 passed, 0 failed (2,474 checks)
   * - flit_codec_pkg
     - 19346 passed, 0 failed
   * - line_regs
     - 145287 passed, 0 failed
   * - link_reset
     - 1 passed, 0 failed (32,181 flits written, 31,268 read, 27,534 requests done)
   * - replay_seq
     - 3012702 passed, 0 failed
   * - replay_store
     - 15006 passed, 0 failed
   * - rx_line
     - 1 passed, 0 failed
   * - script_engine
     - PASS (327,452 dwords checked)
   * - tx_fifo
     - 1 passed, 0 failed (3,989 checks)
   * - tx_line
     - PASS

The target was seen to fail once on a bad input: with a copy of ``rtl/tx_fifo.sv`` whose
read pointer crosses to pclk in binary instead of Gray code, ``make unit-test-tx_fifo``
stopped on the FIFO's own assertion (``flit started without room``) and exited 1. The unit testbenches are not part of
CI or of ``make signoff``.

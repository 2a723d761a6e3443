Release 2.0
===========

Release 2.0 is release 1.1's RTL with functional clock gating (Specification, Clock
gating), laid out again from synthesis on release 1.1's outline, with every pin at its
release 1.1 place and in its order. The banks were chosen from the power census of
release 1.1 (runs record "Census of release 1.1").

Clock trees with gates
----------------------

The flow's clock tree stage was built for ungated registers, so each gate first got a tree
of its own and the trees above were balanced against it. The runs below were made on the
gated RTL in a build folder of their own, at 4 threads, from synthesis to the routed
layout, and measured by ``make check-clocks`` (extracted, slow corner). Insertion is from
the clock pin to the latest sink, in func and capture.

.. list-table:: Clock tree attempts (ps)
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Tree
     - ``core_clk`` func / capture
     - ``pclk`` func / capture
     - skew ``core_clk``
     - skew ``pclk``
   * - 21 gates, trees from the OCC outputs only, as in release 1.1: nothing is built
       behind a gate, so each ICGx1 drove its bank and the root tree was padded to match
     - 4,300 and more
     - 3,400 and more
     - 625
     - 613
   * - 21 gates, the gates' nets named in the same call as the OCC outputs
     - 349.9 / 389.0
     - 403.0 / 443.4
     - 134.8
     - 135.2
   * - Trees below the gates built first, then from the OCC outputs (ICGx4). The second
       call reaches each gate early by the time behind it. The SRAM clock buffers were fed
       from nets that drive gates, which are early (SRAM skew 144 ps)
     - 244.8 / 284.0
     - 309.0 / 348.9
     - 24.6
     - 144.0
   * - As above, the gates' nets left out of the SRAM feeds, ICGx5, and the root buffer
       below each gate taken out
     - 252.9 / 292.2
     - 315.0 / 355.4
     - 19.8
     - 20.6
   * - As above with the root buffer kept as a BUFx12f
     - 260.0 / 298.9
     - 330.9 / 370.5
     - 15.1
     - 28.2
   * - 49 gates (fault slots, packer lines and counters gated one by one, banks of at most
       256 flops), ICGx5, BUFx24 root buffer below each gate
     - 265.7 / 306.2
     - 321.0 / 360.3
     - 18.2
     - 38.5
   * - 49 gates, ICGx8DC, root buffer taken out
     - 256.8 / 297.5
     - 307.4 / 346.8
     - 21.6
     - 23.4
   * - 49 gates, ICGx8DC, the tree below each gate flattened so that the gate drives its
       leaf buffers (38 of 49 trees; the rest had only leaves)
     - 249.2 / 290.0
     - 300.4 / 340.2
     - 9.3
     - 26.3

The stage breakdown of the last layout's latest ``pclk`` sink in capture
(``scripts/clock_stages.tcl``): port buffer 26 ps, OCC capture gate, test mux and mode mux
89 ps, three trunk levels 116 ps, the gate 45 ps with 14 ps of wire behind it, and the leaf
buffer 33 ps. Gated and ungated registers land within 24 ps of each other in both domains.
The gate delay itself is what the trees pay: ``pclk`` capture insertion was 325.5 ps in
release 1.1 and is 340.2 ps here, 9.8 ps inside the limit.

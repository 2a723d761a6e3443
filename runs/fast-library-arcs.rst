Fast-corner arcs of the XOR2 and XNOR2 cells
============================================

Earlier notes said that one fast library lacks the A to Y arcs of its XOR and XNOR cells,
so that fast-corner hold through them was approximate. A reading of the libraries shows
that the arcs are there. The statement is corrected here.

What the libraries hold
-----------------------

The flow reads ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz`` for the RVT simple cells
at the fast corner. In the kit that file is a link to
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz``, whose library is named
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``. Its XOR2 and XNOR2 cells (xp5, x1 and x2) have
three timing arcs from each input to Y: a positive-unate arc and a negative-unate arc, each
under a ``when`` condition on the other input, and a third, non-unate arc without a
condition. The slow library (``asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120``) and the LVT
libraries at both corners have only the two conditional arcs.

.. code-block:: text

   cell (XOR2x1_ASAP7_75t_R)  pin (Y)
     related_pin : "A";  timing_sense : positive_unate;  when : "!B";
     related_pin : "A";  timing_sense : non_unate;
     related_pin : "A";  timing_sense : negative_unate;  when : "B";

When both corners are loaded in one session, as in the flow's stages from the tree repair
on, each fast-corner arc is matched to an arc of the slow cell. The unconditioned arc has no
match, and the router passes it by with a warning in each such stage:

.. code-block:: text

   [WARNING STA-1122] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2x1_ASAP7_75t_R A to Y: the linked cell has no such group, so it is passed by.
   [WARNING STA-1122] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2x2_ASAP7_75t_R A to Y: the linked cell has no such group, so it is passed by.
   [WARNING STA-1122] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XNOR2x1_ASAP7_75t_R A to Y: the linked cell has no such group, so it is passed by.
   [WARNING STA-1122] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XNOR2x2_ASAP7_75t_R A to Y: the linked cell has no such group, so it is passed by.

What it changes
---------------

The conditional arcs carry the cell's real behaviour: a rising A gives a rising Y only
while B is low, and the positive-unate arc times exactly that. The unconditioned arc is an
envelope that also lets a rising A give a rising Y with the negative-unate arc's table.
Where that table is faster, dropping the arc makes the flow's fast-corner hold through the
A pin look better than the library allows. Over the whole tables, the largest such
difference is 32 ps for the x1 cells and 6 ps for XNOR2x2 (0.4 ps for XOR2x2), at the
tables' far corners of slew and load.

Sign-off times each corner in a session of its own, with the fast libraries alone (its
``timing/MODE/FF`` folders of the real-5 run ``quick5`` read the FF libraries only, and
their logs hold no STA-1122). Every arc is kept there, and its fast-corner hold figures use
all three. The flow's hold repair can therefore end a few picoseconds optimistic on paths
through these cells, and sign-off's hold check is the one that judges them. The real-5
layout has 5,222 RVT XOR2 and XNOR2 cells at x1 and x2 (1,367 x1, 3,855 x2). The xp5
sizes are barred from the flow.

What was not checked
--------------------

No hold path was traced through these cells to size the flow's optimism path by path.

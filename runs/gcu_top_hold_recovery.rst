Hold cells of the top
=====================

The third whole run of A0 left 9,319 hold cells in the top (counted by
instance name in the final DEF). We traced each chain of hold cells to the
pins it feeds on that database:

.. list-table::
   :header-rows: 1

   * - pins fed
     - pins
     - hold cells
   * - scan inputs of the merge queues' flops
     - 5,084
     - 6,116
   * - D of the stream input registers (``u_vtx_input``, ``u_idx_input``)
     - 483
     - 1,489
   * - D of the register block's core registers (``u_regs_core``)
     - 152
     - 401
   * - other scan inputs and D pins
     - 1,041
     - 1,313

Causes
------

- Scan links. The chains were stitched by place before the clock tree.
  Neighbouring queue flops hang on different gated leaves, whose clock paths
  part near the root, so the 5% derates act on most of the 290 ps fast-corner
  latency of each link and clock reconvergence gives nothing back. Restitched
  one leaf at a time after the tree (``restitch_by_leaf`` in
  ``flow/common/scan.tcl``), neighbours share their path down to the leaf and
  only links between leaves can miss. The slices' chain ends stay where the
  RTL wires them.
- Configuration bits. The shadow registers on ``axi_clk`` feed the core
  registers of ``u_regs_core``. The builder ended the ``axi_clk`` tree about
  60 ps before the core tree there, so each bit took up to ten hold cells.
  Nine ``BUFx2`` ahead of the ``axi_clk`` root bring the shadow registers to
  within 20 ps of the core registers they feed (``clock.tcl``). At 10 ps, the
  counters' clear paths from the register block lost 30 ps of setup.
- Stream inputs. At sign-off the input registers were 15 ps after the port
  registers' mean arrival, not 40 ps as the routed-top record said: that
  figure was the early arrival of the reference register against the late
  arrival of the input register, and almost all of it is the 5% derates on
  about 290 ps of clock latency. We fed the input gates one tree level higher
  (run ``top_r4``): the registers then came 41.6 ps before the mean at
  sign-off (47 ps allowed), 650 hold cells went, but the skid gate's enable
  lost 40 ps of setup (+34.3 ps at the slow corner against +73.9 ps). We took
  that change out again, because the specification's margins come before
  area. The stream inputs keep their hold cells.

Figures
-------

Flow figures are the final stage's (flow extraction); the last two rows are
sign-off's. ``top_r4`` and ``top_r5`` are the layouts that had a whole
sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold cells
     - top cells
     - setup slow (ps)
     - hold fast (ps)
   * - third A0 run
     - stitch by place
     - 9,319
     - 58,446
     - +9.6
     - +7.8
   * - ``top_restitch``
     - chains by leaf
     - 4,073
     - 53,604
     - +24.7
     - +10.8
   * - ``top_r3``
     - and input gates one level up
     - 3,418
     - 52,930
     - +36.7
     - +13.1
   * - ``top_r4``
     - and the ``axi_clk`` tree within 20 ps
     - 3,045
     - 52,559
     - +37.2
     - +13.9
   * - ``top_r5`` (kept)
     - chains by leaf and ``axi_clk`` within 20 ps
     - 3,463
     - 53,013
     - +42.3
     - +14.0

Top cells leave out taps, end caps and fill, and count the eight slices and
the spares (1,814 now against 1,514, since the spares are now sized for the
routed area).

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - third A0 run
     - ``top_r4``
     - ``top_r5``
   * - setup slack, slow corner
     - +73.9 ps
     - +34.3 ps
     - +40.1 ps
   * - hold slack, fast corner
     - +6.0 ps
     - +13.1 ps
     - +12.9 ps
   * - port skew of the core clock, slow corner
     - 15.4 ps
     - 41.6 ps
     - 22.5 ps
   * - power of the workload
     - 239.01 mW
     - 239.02 mW
     - 239.11 mW
   * - placed cells of the top (sign-off's count)
     - 59,620
     - 52,551
     - 53,005

Block count
-----------

Counted as above (logic, tree, repair and spare cells, no taps, end caps or
fill), eight slices and the top's own cells:

.. list-table::
   :header-rows: 1

   * - stage
     - slice
     - top's own
     - block
     - against 194,000
   * - placed (``3_place.def``)
     - 18,972
     - 47,445
     - 199,221
     - +2.7%
   * - routed (``6_final.def``)
     - 23,212
     - 53,005
     - 238,701
     - +23%

The routed block is 4,400 cells smaller than before. The slice grew by 270
cells of spares, and eight copies of its hold and tree cells (4,240 a slice)
are now the largest part of the growth from placement.

Setup at the slow corner is 33.8 ps below the third run's. The worst path
now runs from ``rec_ready`` to the enable of the output's skid gate: its
logic takes 213 ps against 140 ps in the third run (flow extraction), and the
core clock tree has ten levels against seven, since the tree balances the
slices' pins to the slice's new views. Neither comes from the chains or the
``axi_clk`` buffers, which touch no functional path of the core clock, but
we have not found why the placement moved.

What was not done
-----------------

- The stream input registers keep 1,723 hold cells on 545 pins, and the
  register block's core registers 372 on 152 pins (``top_r5``). The first
  come from the derates on the clock latency between the ports' reference
  register and the input registers, which no move of the tree within the
  port skew limit removes without the setup cost above. The second come from
  the 20 ps left between the two clocks' trees, which the counters' clear
  paths need.
- The other scan links keep 1,042 hold cells (976 in the merge queues), at
  the 1,669 places where a chain passes from one leaf to the next.
- The spine's repair buffers were not touched.

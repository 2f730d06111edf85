Core reset into the AXI side, and the SRAM derate of flat timing
================================================================

Two faults reached every configuration: the fall of ``rst_n`` entered the AXI
registers through logic, and flat timing priced the SRAMs at the corners' 5%
instead of their own 10%.

Reset path
----------

``gcu_top`` passed ``core_active & core_rst_sync_n`` to ``gcu_regs`` as the
core's ready. ``core_rst_sync_n`` is the core reset synchronizer's output,
which ``rst_n`` clears at once, so its fall reached ``bvalid_q``, ``rvalid_q``,
``RUN``, the commit and clear requests, the shadow write enables and both AXI
clock gates through logic, at any point of the ``axi_clk`` cycle. The same
pattern held for the AXI reset, whose synchronizer output opened both AXI
clock gates through an OR.

``checks/reset_reach.tcl`` traces each synchronizer's output through cells
without state and fails on any clock-gate enable, on a register of the other
clock reached through logic, and on any core register reached through logic.
On the synthesized top of 258062e, built from that commit's RTL:

.. code-block:: text

   reach: core u_core_reset_sync.stage2_n$_DFF_PN0_ -> 2 gate logic axi_clk
   reach: core u_core_reset_sync.stage2_n$_DFF_PN0_ -> 3 port logic
   reach: core u_core_reset_sync.stage2_n$_DFF_PN0_ -> 1 register direct core_clk
   reach: core u_core_reset_sync.stage2_n$_DFF_PN0_ -> 122 register logic axi_clk
   reach: axi u_axi_reset_sync.stage2_n$_DFF_PN0_ -> 2 gate logic axi_clk
   reach: axi u_axi_reset_sync.stage2_n$_DFF_PN0_ -> 5 port logic
   reach: axi u_axi_reset_sync.stage2_n$_DFF_PN0_ -> 128 register logic axi_clk
   RESET REACH FAIL: core reset reaches axi_clk register through logic: u_regs.bvalid_q$_SDFF_PP0_/D
   RESET REACH FAIL: core reset reaches axi_clk register through logic: u_regs.rvalid_q$_SDFF_PP0_/D
   RESET REACH FAIL: core reset reaches clock-gate enable (logic): u_regs.u_rdata_gate.u_icg/ENA
   RESET REACH FAIL: 126 endpoints in /work/tmp/oldsynth/synth.v

The first mend passed ``core_active`` alone, a core register that the top's
reset register clears at the second ``clk`` edge after ``rst_n`` falls. The
bench's ``reset_core`` run then failed:

.. code-block:: text

   BENCH FAIL: reset_core: read of core register 020 completed during rst_n (cycle 736)

The bench refuses a core-domain transfer at an ``axi_clk`` edge when ``rst_n``
was already low at the edge before. A response that rises at the first
``axi_clk`` edge after ``rst_n`` falls is taken at the second, so it must not
be shown, yet nothing registered can know of a fall that came less than a
cycle before that edge. The kept mend therefore adds a register on
``axi_clk`` that takes the synchronizer's output directly, as a further
stage, and holds ``axi_rvalid`` and ``axi_bvalid`` of a core-domain access low
while it is low, unless the response was already shown. Held responses are
given once the synchronizer releases, with the values from before the reset.
Both AXI clock gates now open for the AXI reset from a register, one edge
late. The bench's reset runs pass on the RTL of A0 and of B0.

This register, like the top's reset register, takes an asynchronously falling
signal in a single stage and feeds logic from it. It has the rest of the
``axi_clk`` cycle to settle, which the check does not judge. On A0's routed
layouts of release 2.2, with the flat timing check's inputs at the slow corner
and ``report_checks -from`` the register's output added by hand after the
check's own reports, its worst path ends at the ``axi_bvalid`` port with
+590.0 ps of setup slack (``axi_rvalid`` +594.1 ps), and its worst path to a
register (``u_regs.w_held_q``) has +1,483.3 ps. That slack is the time a
metastable output has to resolve; no failure rate was computed from it.

SRAM derate
-----------

The slices' constraints derate both SRAMs by 10%, but the top's constraints
cannot, since the top's own runs see no SRAM, and the flat check read only the
top's. Every path from an SRAM output was priced about 10.9 ps early (a
218 ps arc at 5% instead of 10%). The flat check now reads
``constraints/sram_derate.sdc`` and measures the arc before it times. On the
routed slice, alone, the measurement reads x1.100 and x0.900 with the file and
x1.050 and x0.950 without it.
